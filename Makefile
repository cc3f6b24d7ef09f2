# ==============================================================================
# Makefile    Flow, checks and CI of the detector block
# ==============================================================================

DESIGN     := batumira_jd
BUILD_ROOT ?= build/$(DESIGN)
THREADS    ?= 8
STAMPS     := $(BUILD_ROOT)/stamps

export BUILD_ROOT THREADS
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS    := yosys -c
SIGNOFF  := signoff run signoff/$(DESIGN).toml

RTL := $(shell grep -o '"rtl/[^"]*"' design.json | tr -d '"')

SYNTH_V       := $(BUILD_ROOT)/synth/synth.v
FLOORPLAN_ODB := $(BUILD_ROOT)/floorplan/floorplan.odb
PDN_ODB       := $(BUILD_ROOT)/pdn/pdn.odb
PLACE_ODB     := $(BUILD_ROOT)/place/place.odb
GROUTE_ODB    := $(BUILD_ROOT)/groute/groute.odb
CTS_ODB       := $(BUILD_ROOT)/cts/cts.odb
ROUTE_ODB     := $(BUILD_ROOT)/route/route.odb
ECO_ODB       := $(BUILD_ROOT)/eco/eco.odb
FINAL_ODB     := $(BUILD_ROOT)/final/final.odb
FINAL_GDS     := $(BUILD_ROOT)/final/final.gds
FINAL_V       := $(BUILD_ROOT)/final/final.v

.PHONY: all synth floorplan pdn place groute check-floorplan check-floorplan-broken \
        early signoff-ci ci image clean FORCE check-loops check-loops-broken \
        loop-slack reset-xcheck reset-xcheck-broken cts route eco final gds signoff \
        signoff-checks scan-shift scan-shift-broken clock-balance clock-balance-broken views \
        power-sources power-sources-broken scan-shift-sram-broken clock-insertion-broken

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp lists the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A constraint that names nothing is only a warning to OpenSTA.
unmatched = grep -E '^\[(ERROR|WARNING) STA-[0-9]+\].*(not found|no valid objects|matches nothing)' $(1)

$(STAMPS)/synth.sha: design.json $(RTL) flow/setup.tcl flow/synth.tcl FORCE
	$(stamp)

$(STAMPS)/floorplan.sha: $(SYNTH_V) flow/setup.tcl flow/floorplan.tcl FORCE
	$(stamp)

$(STAMPS)/pdn.sha: $(FLOORPLAN_ODB) flow/setup.tcl flow/pdn.tcl FORCE
	$(stamp)

$(STAMPS)/place.sha: $(PDN_ODB) flow/setup.tcl flow/scan.tcl flow/place.tcl constraints/func.sdc FORCE
	$(stamp)

$(STAMPS)/groute.sha: $(PLACE_ODB) flow/setup.tcl flow/groute.tcl constraints/func.sdc FORCE
	$(stamp)

$(STAMPS)/cts.sha: $(PLACE_ODB) flow/setup.tcl flow/cts.tcl constraints/func.sdc FORCE
	$(stamp)

$(STAMPS)/route.sha: $(CTS_ODB) flow/setup.tcl flow/route.tcl constraints/func.sdc FORCE
	$(stamp)

$(STAMPS)/eco.sha: $(ROUTE_ODB) flow/setup.tcl flow/eco.tcl flow/extract.tcl constraints/func.sdc FORCE
	$(stamp)

$(STAMPS)/final.sha: $(ECO_ODB) flow/setup.tcl flow/finish.tcl flow/stream.py FORCE
	$(stamp)

FORCE:

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth: $(SYNTH_V)
$(SYNTH_V): $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(YOSYS) flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

floorplan: $(FLOORPLAN_ODB)
$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

pdn: $(PDN_ODB)
$(PDN_ODB): $(STAMPS)/pdn.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

groute: $(GROUTE_ODB)
$(GROUTE_ODB): $(STAMPS)/groute.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/groute.tcl > $(@D)/groute.log 2>&1 || (tail -20 $(@D)/groute.log; exit 1)

place: $(PLACE_ODB)
$(PLACE_ODB): $(STAMPS)/place.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	@if $(call unmatched,$(@D)/place.log) || [ -s $(@D)/unconstrained.rpt ]; then \
	    cat $(@D)/unconstrained.rpt; mv $@ $(@D)/place.rejected.odb; exit 1; fi

cts: $(CTS_ODB)
$(CTS_ODB): $(STAMPS)/cts.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)

route: $(ROUTE_ODB)
$(ROUTE_ODB): $(STAMPS)/route.sha
	@mkdir -p $(@D)
	$(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)

# The routed block is extracted as at sign-off and repaired in rounds of a
# session each, with one corner loaded, and then reported at each corner in
# sessions of their own.
ECO_ROUNDS := 1:slow 2:fast 3:slow

# $(call repair_rounds,DATABASE,ROUNDS) runs the rounds on DATABASE in the
# target's folder, whose parent is the build folder of the session.
define repair_rounds
	rm -rf $(@D)
	@mkdir -p $(@D)
	@source=$(1); \
	for step in $(2) report:slow report:fast; do \
	    round=$${step%%:*}; corner=$${step##*:}; log=$(@D)/eco_$${round}_$$corner.log; \
	    echo "eco: round $$round at the $$corner corner"; \
	    BUILD_ROOT=$(patsubst %/eco,%,$(@D)) ECO_ROUND=$$round ECO_CORNER=$$corner ECO_SOURCE=$$source \
	        ECO_TARGET=$(@D)/round_$$round.odb $(OPENROAD) flow/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    [ $$round = report ] || source=$(@D)/round_$$round.odb; \
	done; \
	cp $$source $@
endef

eco: $(ECO_ODB)
$(ECO_ODB): $(STAMPS)/eco.sha
	$(call repair_rounds,$(ROUTE_ODB),$(ECO_ROUNDS))

# $(call finish_block,BUILD_FOLDER) writes the database, DEF and netlist in
# one session and the GDS from KLayout, so the GDS is made last and is the
# stage's target.
define finish_block
	@mkdir -p $(@D)
	BUILD_ROOT=$(1) $(OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 || (tail -20 $(@D)/finish.log; exit 1)
	klayout -zz -r flow/stream.py -rd build_root=$(1) > $(@D)/stream.log 2>&1 \
	    || (tail -20 $(@D)/stream.log; exit 1)
endef

final gds: $(FINAL_GDS)
$(FINAL_GDS): $(STAMPS)/final.sha
	$(call finish_block,$(BUILD_ROOT))
$(FINAL_ODB) $(FINAL_V): $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS           := $(BUILD_ROOT)/views
SIGNOFF_RESULTS ?= build/signoff/$(DESIGN)

.PHONY: read-views read-views-broken read-views-antenna-broken

$(STAMPS)/extract.sha: $(FINAL_ODB) flow/setup.tcl flow/extract.tcl FORCE
	$(stamp)

$(STAMPS)/views.sha: $(FINAL_ODB) flow/setup.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)

$(STAMPS)/models.sha: $(FINAL_ODB) $(BUILD_ROOT)/place/scan_chains.rpt flow/setup.tcl flow/power_model.tcl \
        flow/timing_model.tcl constraints/func.sdc constraints/shift.sdc scripts/scan_shift.sh scripts/scan_netlist.tcl \
        tests/scan_shift_tb.sv tests/scan_shift_cells.v FORCE
	$(stamp)

# The block is extracted as at sign-off, in a session of its own because
# extraction rewrites the wires that it reads.
$(VIEWS)/$(DESIGN)_slow.spef: $(STAMPS)/extract.sha
	@mkdir -p $(VIEWS)/extract
	EXTRACT_ODB=$(FINAL_ODB) EXTRACT_DIR=$(VIEWS)/extract openroad -no_init -threads 1 -exit flow/extract.tcl \
	    > $(VIEWS)/extract/extract.log 2>&1 || (tail -20 $(VIEWS)/extract/extract.log; exit 1)
	mv $(VIEWS)/extract/fast.spef $(VIEWS)/$(DESIGN)_fast.spef
	mv $(VIEWS)/extract/slow.spef $@
	rm -f $(VIEWS)/extract/nominal.spef
$(VIEWS)/$(DESIGN)_fast.spef: $(VIEWS)/$(DESIGN)_slow.spef

# The netlist and the functional SDC come from the session that writes the
# abstract, which is written last and is the target. The scan shift SDC is
# resolved in a session of its own.
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sha $(VIEWS)/$(DESIGN)_slow.spef
	$(OPENROAD) flow/views.tcl > $(@D)/views.log 2>&1 || (tail -20 $(@D)/views.log; exit 1)
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_func.sdc: $(VIEWS)/$(DESIGN).lef

$(VIEWS)/$(DESIGN)_shift.sdc: $(STAMPS)/views.sha $(VIEWS)/$(DESIGN)_slow.spef
	VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(@D)/views_shift.log 2>&1 \
	    || (tail -20 $(@D)/views_shift.log; exit 1)

# The Liberty models of each mode and corner. Power comes first, from the
# workload activity in sign-off's results for the func models and from a
# scan shift simulation of the layout for the shift models. Each
# characterization point is then timed in a session of its own with one
# corner loaded, MODEL_JOBS at a time, and each pair of libraries is written
# from its points.
MODEL_POINTS  := nominal clock16 clock8 clock2 clock1 data16 data8 data2 data1
MODEL_JOBS    ?= 4
MODEL_THREADS ?= 2
MODELS        := $(foreach corner,slow fast,$(foreach mode,func shift,$(if $(filter func,$(mode)),,$(mode)_)$(corner)))
MODEL_FILES    = $(foreach model,$(MODELS),$(1)/$(DESIGN)_$(model).lib $(1)/$(DESIGN)_$(model)_min.lib)

# $(call write_models,BUILD_FOLDER,SIGNOFF_RESULTS)
define write_models
	@mkdir -p $(1)/views/measure
	scripts/scan_shift.sh -o $(1)/views/scan_shift -r $(1)/place/scan_chains.rpt -a $(1)/views/scan_shift/activity.vcd \
	    $(1)/final/final.odb > $(1)/views/scan_shift.log 2>&1 || { tail -20 $(1)/views/scan_shift.log; exit 1; }
	@for mode in func shift; do for corner in slow fast typ; do \
	    log=$(1)/views/power_$$corner.log; [ $$mode = func ] || log=$(1)/views/power_shift_$$corner.log; \
	    BUILD_ROOT=$(1) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ACTIVITY=$(1)/views/scan_shift/activity.vcd \
	        SIGNOFF_RESULTS=$(2) $(OPENROAD) flow/power_model.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	@for mode in func shift; do for corner in slow fast; do for point in $(MODEL_POINTS); do \
	    echo $$mode $$corner $$point; \
	done; done; done | xargs -P $(MODEL_JOBS) -n 3 sh -c 'BUILD_ROOT=$(1) THREADS=$(MODEL_THREADS) VIEW_STEP=measure \
	    VIEW_MODE=$$0 VIEW_CORNER=$$1 VIEW_POINT=$$2 openroad -no_init -threads $(MODEL_THREADS) -exit flow/timing_model.tcl \
	    > $(1)/views/measure/$$0_$$1_$$2.log 2>&1 || { tail -20 $(1)/views/measure/$$0_$$1_$$2.log; exit 255; }'
	@for mode in func shift; do for corner in slow fast; do \
	    BUILD_ROOT=$(1) VIEW_STEP=write VIEW_MODE=$$mode VIEW_CORNER=$$corner sta -no_init -no_splash -exit flow/timing_model.tcl \
	        > $(1)/views/model_$${mode}_$$corner.log 2>&1 || { tail -20 $(1)/views/model_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

$(VIEWS)/$(DESIGN)_slow.lib: $(STAMPS)/models.sha $(VIEWS)/$(DESIGN)_slow.spef
	$(call write_models,$(BUILD_ROOT),$(SIGNOFF_RESULTS))
$(filter-out $(VIEWS)/$(DESIGN)_slow.lib,$(call MODEL_FILES,$(VIEWS))): $(VIEWS)/$(DESIGN)_slow.lib

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)/$(DESIGN).gds $(call MODEL_FILES,$(VIEWS)) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_shift.sdc

READ_BACK   := $(VIEWS)/read_back
READ_POINTS := nominal weak between
read_runs    = $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach point,$(READ_POINTS),$(1) $(mode) $(corner) $(point))))

# $(call read_timing,BUILD_FOLDER,SIGNOFF_RESULTS,READ_BACK) times every port
# of the block as sign-off does and of its models as the chip does, in each
# mode, at each corner and at each read-back point. The chip's budgets away
# from the nominal point count from the block's clock arrival there, so the
# block runs first.
define read_timing
	@mkdir -p $(3)
	@for step in block chip; do \
	    if [ $$step = block ]; then runs="$(call read_runs,block)"; else runs="$(call read_runs,chip)"; fi; \
	    echo $$runs | xargs -P $(MODEL_JOBS) -n 4 sh -c 'if [ $$0 = block ]; \
	        then tool="openroad -no_init -threads $(MODEL_THREADS) -exit"; else tool="sta -no_init -no_splash -exit"; fi; \
	        BUILD_ROOT=$(1) SIGNOFF_RESULTS=$(2) READ_BACK=$(3) THREADS=$(MODEL_THREADS) READ_STEP=$$0 READ_MODE=$$1 \
	        READ_CORNER=$$2 READ_POINT=$$3 $$tool scripts/read_timing.tcl > $(3)/$$0_$$1_$$2_$$3.log 2>&1 \
	        || { tail -20 $(3)/$$0_$$1_$$2_$$3.log; exit 255; }' || exit 1; \
	done
endef

# The views are read as the chip reads them and set beside sign-off's
# extraction and timing in SIGNOFF_RESULTS. The netlist is linked in a
# session of its own, ahead of the macro read-back that reports.
read-views: views
	@mkdir -p $(READ_BACK)
	READ_STEP=netlist $(OPENROAD) scripts/read_views.tcl > $(READ_BACK)/netlist.log 2>&1 \
	    || (tail -20 $(READ_BACK)/netlist.log; exit 1)
	$(call read_timing,$(BUILD_ROOT),$(SIGNOFF_RESULTS),$(READ_BACK))
	SIGNOFF_RESULTS=$(SIGNOFF_RESULTS) $(OPENROAD) scripts/read_views.tcl > $(READ_BACK)/macro.log 2>&1 \
	    || (tail -40 $(READ_BACK)/macro.log; exit 1)
	@sed -n '/^Antenna data/,/^$$/p' $(VIEWS)/read_back.rpt
	@sed -n '/^Models against sign-off/,/^$$/p' $(VIEWS)/read_back.rpt
	@sed -n '/^Power/,/^$$/p' $(VIEWS)/read_back.rpt
	@tail -1 $(VIEWS)/read_back.rpt

# Failing cases of the read-back. Each runs after the read-back of the
# layout in BUILD_ROOT, which another layout's targets name with
# READ_CASE_BASE empty.
READ_CASES     := read-views-broken read-views-antenna-broken read-views-derate-broken read-views-power-broken \
                  read-views-shift-power-broken read-views-scan-broken
READ_CASE_BASE ?= read-views
.PHONY: $(READ_CASES)
$(READ_CASES): $(READ_CASE_BASE)

# $(call read_damaged,CASE,MODE,CORNER,FAILURE) reads back the models in
# READ_BACK/CASE, where one mode and corner is damaged, beside the good
# read-back's other results, and passes only if the read-back fails with
# FAILURE and nothing else.
define read_damaged
	@for model in $(MODELS); do for file in $(DESIGN)_$$model.lib $(DESIGN)_$${model}_min.lib; do \
	    [ -f $(READ_BACK)/$(1)/$$file ] || cp $(VIEWS)/$$file $(READ_BACK)/$(1)/; \
	done; done
	cp $(READ_BACK)/*.tsv $(READ_BACK)/netlist.txt $(READ_BACK)/netlist.log $(READ_BACK)/$(1)/
	@for point in $(READ_POINTS); do \
	    READ_STEP=chip READ_MODE=$(2) READ_CORNER=$(3) READ_POINT=$$point READ_MODELS=$(READ_BACK)/$(1) \
	        READ_BACK=$(READ_BACK)/$(1) SIGNOFF_RESULTS=$(SIGNOFF_RESULTS) sta -no_init -no_splash -exit \
	        scripts/read_timing.tcl > $(READ_BACK)/$(1)/chip_$$point.log 2>&1 \
	        || { tail -20 $(READ_BACK)/$(1)/chip_$$point.log; exit 1; }; \
	done
	@if READ_MODELS=$(READ_BACK)/$(1) READ_BACK=$(READ_BACK)/$(1) READ_REPORT=$(READ_BACK)/$(1)/read_back.rpt \
	    SIGNOFF_RESULTS=$(SIGNOFF_RESULTS) $(OPENROAD) scripts/read_views.tcl > $(READ_BACK)/$(1)/macro.log 2>&1; then \
	    echo "read_views passed the $(1) case"; exit 1; fi
	@grep -E '$(4)' $(READ_BACK)/$(1)/read_back.rpt | head -5
	@if grep '^FAIL' $(READ_BACK)/$(1)/read_back.rpt | grep -v -E '$(4)'; then \
	    echo "read_views failed the $(1) case for more than its damage"; exit 1; fi
endef

# The read-back must reject a functional slow model written without the
# derates in its checks.
read-views-derate-broken:
	@rm -rf $(READ_BACK)/derate
	@mkdir -p $(READ_BACK)/derate
	VIEW_STEP=write VIEW_MODE=func VIEW_CORNER=slow VIEW_DERATE=0 VIEW_OUTPUT=$(READ_BACK)/derate \
	    VIEW_MEASURED=$(VIEWS)/measure VIEW_POWER=$(VIEWS) sta -no_init -no_splash -exit flow/timing_model.tcl \
	    > $(READ_BACK)/derate/model.log 2>&1 || (tail -20 $(READ_BACK)/derate/model.log; exit 1)
	$(call read_damaged,derate,func,slow,^FAIL func slow .* optimistic)

# The read-back must reject a functional slow model without its leakage and
# internal power.
read-views-power-broken:
	@rm -rf $(READ_BACK)/power
	@mkdir -p $(READ_BACK)/power
	@for file in $(DESIGN)_slow.lib $(DESIGN)_slow_min.lib; do \
	    sed -e '/cell_leakage_power/d' -e '/internal_power () {/,/^      }$$/d' $(VIEWS)/$$file > $(READ_BACK)/power/$$file; \
	    if cmp -s $(VIEWS)/$$file $(READ_BACK)/power/$$file; then echo "no power data found in $$file"; exit 1; fi; \
	done
	$(call read_damaged,power,func,slow,^FAIL func slow power)

# The read-back must reject a shift slow model without the internal power of
# its clock pins.
read-views-shift-power-broken:
	@rm -rf $(READ_BACK)/shift_power
	@mkdir -p $(READ_BACK)/shift_power
	@for file in $(DESIGN)_shift_slow.lib $(DESIGN)_shift_slow_min.lib; do \
	    sed '/internal_power () {/,/^      }$$/d' $(VIEWS)/$$file > $(READ_BACK)/shift_power/$$file; \
	    if cmp -s $(VIEWS)/$$file $(READ_BACK)/shift_power/$$file; then echo "no internal power found in $$file"; exit 1; fi; \
	done
	$(call read_damaged,shift_power,shift,slow,^FAIL shift slow power)

# The read-back must reject a shift slow model without the pin scan_in[3].
read-views-scan-broken:
	@rm -rf $(READ_BACK)/scan
	@mkdir -p $(READ_BACK)/scan
	@for file in $(DESIGN)_shift_slow.lib $(DESIGN)_shift_slow_min.lib; do \
	    sed '/^      pin ("scan_in\[3\]") {$$/,/^      }$$/d' $(VIEWS)/$$file > $(READ_BACK)/scan/$$file; \
	    if cmp -s $(VIEWS)/$$file $(READ_BACK)/scan/$$file; then echo "no pin scan_in[3] found in $$file"; exit 1; fi; \
	done
	$(call read_damaged,scan,shift,slow,^FAIL.*(scan_in\[3\]|Liberty shift_slow(_min)? has 262 signal pins))

# The read-back must reject an abstract without the pin dec_apr_data[0].
read-views-broken:
	@mkdir -p $(READ_BACK)/broken
	cp $(READ_BACK)/*.tsv $(READ_BACK)/broken/
	sed '/^  PIN dec_apr_data\[0\]$$/,/^  END dec_apr_data\[0\]$$/d' $(VIEWS)/$(DESIGN).lef > $(READ_BACK)/broken/$(DESIGN).lef
	@if cmp -s $(VIEWS)/$(DESIGN).lef $(READ_BACK)/broken/$(DESIGN).lef; then echo "no pin found to remove"; exit 1; fi
	READ_STEP=netlist READ_BACK=$(READ_BACK)/broken $(OPENROAD) scripts/read_views.tcl \
	    > $(READ_BACK)/broken/netlist.log 2>&1 || (tail -20 $(READ_BACK)/broken/netlist.log; exit 1)
	@if READ_LEF=$(READ_BACK)/broken/$(DESIGN).lef READ_BACK=$(READ_BACK)/broken \
	    READ_REPORT=$(READ_BACK)/broken/read_back.rpt SIGNOFF_RESULTS=$(SIGNOFF_RESULTS) \
	    $(OPENROAD) scripts/read_views.tcl > $(READ_BACK)/broken/macro.log 2>&1; then \
	    echo "read_views passed an abstract without dec_apr_data[0]"; exit 1; fi
	@grep 'FAIL Liberty slow has 263 signal pins, the LEF 262' $(READ_BACK)/broken/read_back.rpt
	@grep -m 3 'FAIL' $(READ_BACK)/broken/read_back.rpt

# The read-back must reject an abstract whose input dec_apr_data[0] lacks its
# ANTENNAGATEAREA, and one where that entry is 0.1000 um2.
ANTENNA_PIN := dec_apr_data\[0\]

read-views-antenna-broken:
	@mkdir -p $(READ_BACK)/antenna
	cp $(READ_BACK)/*.tsv $(READ_BACK)/antenna/
	sed '/^  PIN $(ANTENNA_PIN)$$/,/^  END $(ANTENNA_PIN)$$/{/ANTENNAGATEAREA/d}' $(VIEWS)/$(DESIGN).lef \
	    > $(READ_BACK)/antenna/missing.lef
	sed '/^  PIN $(ANTENNA_PIN)$$/,/^  END $(ANTENNA_PIN)$$/s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 0.1000/' \
	    $(VIEWS)/$(DESIGN).lef > $(READ_BACK)/antenna/wrong.lef
	@for case in missing wrong; do \
	    if cmp -s $(VIEWS)/$(DESIGN).lef $(READ_BACK)/antenna/$$case.lef; then echo "no gate area found to change"; exit 1; fi; \
	done
	READ_STEP=netlist READ_BACK=$(READ_BACK)/antenna $(OPENROAD) scripts/read_views.tcl \
	    > $(READ_BACK)/antenna/netlist.log 2>&1 || (tail -20 $(READ_BACK)/antenna/netlist.log; exit 1)
	@for case in missing wrong; do \
	    if READ_LEF=$(READ_BACK)/antenna/$$case.lef READ_BACK=$(READ_BACK)/antenna \
	        READ_REPORT=$(READ_BACK)/antenna/$$case.rpt SIGNOFF_RESULTS=$(SIGNOFF_RESULTS) \
	        $(OPENROAD) scripts/read_views.tcl > $(READ_BACK)/antenna/$$case.log 2>&1; then \
	        echo "read_views passed the $$case gate area of dec_apr_data[0]"; exit 1; fi; \
	done
	@grep 'FAIL $(ANTENNA_PIN) has no ANTENNAGATEAREA, the final database gives' $(READ_BACK)/antenna/missing.rpt
	@grep 'FAIL $(ANTENNA_PIN) ANTENNAGATEAREA is 0.1000 in the LEF, .* from the final database' $(READ_BACK)/antenna/wrong.rpt
	@if grep 'FAIL' $(READ_BACK)/antenna/missing.rpt $(READ_BACK)/antenna/wrong.rpt | grep -v 'ANTENNAGATEAREA'; then \
	    echo "read_views failed the damaged abstracts for more than the gate area"; exit 1; fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(PLACE_ODB)
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a copy with one SRAM turned R90.
check-floorplan-broken: $(PLACE_ODB)
	@mkdir -p $(BUILD_ROOT)/check
	$(OPENROAD) scripts/break_floorplan.tcl > $(BUILD_ROOT)/check/break.log 2>&1
	@if PLACED_ODB=$(BUILD_ROOT)/check/broken.odb CHECK_REPORT=$(BUILD_ROOT)/check/broken.rpt \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_ROOT)/check/broken.log 2>&1; then \
	    echo "check_floorplan passed a macro turned R90"; exit 1; fi
	@grep -q 'is placed R90' $(BUILD_ROOT)/check/broken.rpt
	@grep 'FAIL' $(BUILD_ROOT)/check/broken.rpt

.PHONY: check-floorplan-final check-floorplan-final-broken

# The routed block after tree, eco buffers and fill, held to the same rules
check-floorplan-final: $(FINAL_ODB)
	@mkdir -p $(BUILD_ROOT)/check
	PLACED_ODB=$(FINAL_ODB) CHECK_REPORT=$(BUILD_ROOT)/check/floorplan_final.rpt $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a final copy with one logic cell moved into a macro
# halo, and one with a macro moved up by a row.
check-floorplan-final-broken: $(FINAL_ODB)
	@mkdir -p $(BUILD_ROOT)/check
	@for case in halo shift; do \
	    BREAK_CASE=$$case BREAK_SOURCE=$(FINAL_ODB) BREAK_TARGET=$(BUILD_ROOT)/check/broken_$$case.odb \
	        $(OPENROAD) scripts/break_floorplan.tcl > $(BUILD_ROOT)/check/break_$$case.log 2>&1 \
	        || { tail -20 $(BUILD_ROOT)/check/break_$$case.log; exit 1; }; \
	    if PLACED_ODB=$(BUILD_ROOT)/check/broken_$$case.odb CHECK_REPORT=$(BUILD_ROOT)/check/broken_$$case.rpt \
	        $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_ROOT)/check/broken_$$case.log 2>&1; then \
	        echo "check_floorplan passed the final copy damaged by $$case"; exit 1; fi; \
	done
	@grep 'FAIL  cell .* is in the halo of u_sram_' $(BUILD_ROOT)/check/broken_halo.rpt
	@grep 'FAIL  macro u_sram_.* moved from' $(BUILD_ROOT)/check/broken_shift.rpt
	@rm -f $(BUILD_ROOT)/check/broken_halo.odb $(BUILD_ROOT)/check/broken_shift.odb

early: $(PLACE_ODB)
	$(SIGNOFF) --early $(PLACE_ODB)

signoff-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).ci

# Every step runs, and any failure fails CI. The steps of 2.0 and of 2.1
# run beside those of 1.0 and 1.1, each list in order.
ci:
	$(MAKE) -k -j 3 --no-print-directory ci-main ci-jd4 ci-jd4lp

.PHONY: ci-main ci-jd4 ci-jd4lp
ci-main:
	$(MAKE) -k -j 1 --no-print-directory signoff-ci eco-signoff-ci place early check-floorplan check-floorplan-broken \
	    check-loops check-loops-broken reset-xcheck reset-xcheck-broken scan-shift scan-shift-broken \
	    power-sources power-sources-broken antenna-gds-broken

ci-jd4:
	$(MAKE) -k -j 1 --no-print-directory jd4-signoff-ci jd4-place jd4-early jd4-check-floorplan \
	    jd4-check-floorplan-broken jd4-power-sources

ci-jd4lp:
	$(MAKE) -k -j 1 --no-print-directory jd4lp-signoff-ci jd4lp-place jd4lp-early jd4lp-check-floorplan \
	    jd4lp-power-sources

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_OUT     := build/signoff/$(DESIGN)
SIGNOFF_LOG     := $(BUILD_ROOT)/signoff.log
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)-eco
ECO_SIGNOFF_LOG := build/$(DESIGN)_eco/signoff.log
SIGNOFF_JOBS    ?= 6
RECORD          ?= 0

# From a clean checkout all four layouts are built and signed off in three
# lines that run side by side, each at its own THREADS: 1.0 with release
# 1.1, release 2.0, and release 2.1, whose sign-off waits for 2.0's clock
# balance. The lines are separate make processes that run one job at a
# time, and the logs of the first two are printed when they end. Every
# command and check runs even after a failure, and any failure fails the
# target. With RECORD=1 the command writes the figures of each layout to
# runs/signoff.csv.
SIGNOFF_LINES := build/signoff/lines

signoff:
	$(MAKE) --no-print-directory clean
	@mkdir -p $(SIGNOFF_LINES)
	@status=0; \
	$(MAKE) --no-print-directory signoff-main > $(SIGNOFF_LINES)/main.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory jd4lp-final > $(SIGNOFF_LINES)/jd4lp_final.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory jd4-signoff || status=1; \
	wait $$derivative || status=1; \
	cat $(SIGNOFF_LINES)/jd4lp_final.log; \
	$(MAKE) --no-print-directory jd4lp-signoff || status=1; \
	wait $$main || status=1; \
	cat $(SIGNOFF_LINES)/main.log; \
	exit $$status

.PHONY: signoff-main

# 1.0 is signed off while the ECO of release 1.1 is built on it, with
# SIGNOFF_JOBS checks beside the THREADS of the ECO. The loop slack and the
# clock balance read the command's SPEF.
signoff-main:
	$(MAKE) --no-print-directory $(FINAL_GDS)
	@status=0; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) \
	    < /dev/null > $(SIGNOFF_LOG) 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory $(ECO_GDS) $(ECO_SYNTH_V) || status=1; \
	wait $$release || status=1; \
	tail -40 $(SIGNOFF_LOG); \
	slow=$$(ls $(SIGNOFF_OUT)/parasitics/slow*.spef 2>/dev/null | head -1); \
	fast=$$(ls $(SIGNOFF_OUT)/parasitics/fast*.spef 2>/dev/null | head -1); \
	$(MAKE) -k --no-print-directory signoff-checks LOOP_NETLIST=$(FINAL_V) LOOP_SPEF=$$slow \
	    SCAN_ODB=$(FINAL_ODB) BALANCE_ODB=$(FINAL_ODB) BALANCE_SPEF_SLOW=$$slow BALANCE_SPEF_FAST=$$fast \
	    || status=1; \
	$(ECO_SIGNOFF) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) \
	    < /dev/null > $(ECO_SIGNOFF_LOG) 2>&1 || status=1; \
	tail -40 $(ECO_SIGNOFF_LOG); \
	slow=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/slow*.spef 2>/dev/null | head -1); \
	fast=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/fast*.spef 2>/dev/null | head -1); \
	$(MAKE) -k --no-print-directory eco-checks ECO_SPEF_SLOW=$$slow ECO_SPEF_FAST=$$fast || status=1; \
	exit $$status

signoff-checks: check-floorplan check-floorplan-final check-floorplan-final-broken check-loops \
                check-loops-broken loop-slack reset-xcheck scan-shift clock-balance power-sources \
                antenna-gds antenna-gds-broken

# ------------------------------------------------------------------------------
# Antennas in the GDS
# ------------------------------------------------------------------------------

# check_antennas sees an SRAM only through its abstract, so the kit's antenna
# deck is run on the GDS as well. In this copy a diode or a driver protects a
# gate only on the layers whose metal already joins them. A metal ratio up to
# 220 stands (scripts/antenna_markers.py), and any other marker fails. The
# copy is made at run time by three edits, each of which must be found in
# the result.
KIT_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_TOP ?= $(DESIGN)
ANTENNA_OUT ?= $(BUILD_ROOT)/antenna_gds
STRICT_DECK := $(ANTENNA_OUT)/strict.drc

.PHONY: antenna-gds antenna-gds-broken

$(STRICT_DECK): $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/" \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@if [ $$(grep -c -F -e "put('has_diode', 0)" -e '"d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#{var})' \
	    -e "script_dir = '$(KIT_DECKS)'" $@.new) != 4 ]; then echo "the kit's antenna deck no longer takes the edits"; exit 1; fi
	mv $@.new $@

# $(call strict_antenna,GDS,TOP,FOLDER) runs the copy and reads its markers.
# The deck takes a relative report path from the GDS's folder, and it exits
# with 0 when it cannot write the report, which the reader then misses.
define strict_antenna
	@mkdir -p $(3)
	rm -f $(3)/antenna.lyrdb $(3)/antenna.rpt
	klayout -b -r $(STRICT_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/antenna.lyrdb \
	    -rd threads=$(THREADS) > $(3)/antenna.log 2>&1 || (tail -20 $(3)/antenna.log; exit 1)
	klayout -b -r scripts/antenna_markers.py -rd lyrdb=$(3)/antenna.lyrdb -rd report=$(3)/antenna.rpt
endef

antenna-gds: $(ANTENNA_GDS) $(STRICT_DECK)
	$(call strict_antenna,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_OUT)) || (head -40 $(ANTENNA_OUT)/antenna.rpt; exit 1)
	@head -20 $(ANTENNA_OUT)/antenna.rpt

# The check must reject one inverter whose input takes 400 um of Metal2 and
# no diode.
antenna-gds-broken: $(STRICT_DECK)
	@mkdir -p $(ANTENNA_OUT)/broken
	klayout -b -r scripts/break_antenna.py -rd gds=$(ANTENNA_OUT)/broken/case.gds
	@if $(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(ANTENNA_OUT)/broken/case.gds ANTENNA_TOP=antenna_case \
	    ANTENNA_OUT=$(ANTENNA_OUT)/broken STRICT_DECK=$(STRICT_DECK) > $(ANTENNA_OUT)/broken/check.log 2>&1; then \
	    echo "the strict antenna check passed a gate on 400 um of Metal2"; exit 1; fi
	@grep -m 1 '^Ant.b_Metal2 ' $(ANTENNA_OUT)/broken/antenna.rpt

# ------------------------------------------------------------------------------
# Pictures and cleaning
# ------------------------------------------------------------------------------

image: $(PLACE_ODB)
	$(OPENROAD) scripts/layout_image.tcl > $(BUILD_ROOT)/place/image.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def_file=$(BUILD_ROOT)/place/place.def \
	    -rd lefs=$(BUILD_ROOT)/place/lefs.txt -rd image=$(BUILD_ROOT)/place/layout.png

clean:
	rm -rf $(BUILD_ROOT) $(ECO_ROOT) build/$(DESIGN)4 build/$(DESIGN)4_lp

# ------------------------------------------------------------------------------
# Accumulator loops and reset
# ------------------------------------------------------------------------------

LOOP_NETLIST ?= $(SYNTH_V)
LOOP_SPEF    ?=
LOOPS        := $(BUILD_ROOT)/loops
XCHECK       := $(BUILD_ROOT)/reset_xcheck

check-loops: $(LOOP_NETLIST)
	python3 scripts/check_loops.py $(LOOP_NETLIST) --report $(LOOPS)/check_loops.rpt

# The check must reject a copy with a flop in one acc_re loop and a copy
# without the acc_pwr groups.
check-loops-broken: $(LOOP_NETLIST)
	@mkdir -p $(LOOPS)
	python3 scripts/break_loop.py $(LOOP_NETLIST) $(LOOPS)/broken.v
	@if python3 scripts/check_loops.py $(LOOPS)/broken.v > $(LOOPS)/broken.log; then \
	    echo "check_loops passed a flop in an acc_re loop"; exit 1; fi
	@grep -m 3 'passes through register loop_break_reg' $(LOOPS)/broken.log
	sed 's/acc_pwr/acc_power/g' $(LOOP_NETLIST) > $(LOOPS)/renamed.v
	@if python3 scripts/check_loops.py $(LOOPS)/renamed.v > $(LOOPS)/renamed.log; then \
	    echo "check_loops passed a netlist without acc_pwr"; exit 1; fi
	@grep 'acc_pwr: no flip-flops found' $(LOOPS)/renamed.log

loop-slack: $(LOOP_NETLIST)
	@mkdir -p $(LOOPS)
	LOOP_NETLIST=$(LOOP_NETLIST) LOOP_SPEF=$(LOOP_SPEF) LOOP_REPORT=$(LOOPS)/loop_slack.rpt \
	    sta -no_init -no_splash -threads 4 -exit scripts/loop_slack.tcl

reset-xcheck: $(SYNTH_V)
	scripts/reset_xcheck.sh -o $(XCHECK)/rtl
	scripts/reset_xcheck.sh -o $(XCHECK)/synth $(SYNTH_V)

# The check must reject a register file whose bvalid has no reset.
reset-xcheck-broken:
	@mkdir -p $(XCHECK)/broken
	sed '0,/^\s*bvalid\s*<=\s*1.b0;/{//d}' rtl/jd_axi_regs.sv > $(XCHECK)/broken/jd_axi_regs.sv
	@if cmp -s rtl/jd_axi_regs.sv $(XCHECK)/broken/jd_axi_regs.sv; then \
	    echo "no bvalid reset found to remove"; exit 1; fi
	@if scripts/reset_xcheck.sh -o $(XCHECK)/broken -r $(XCHECK)/broken/jd_axi_regs.sv \
	    > $(XCHECK)/broken/run.log; then \
	    echo "reset_xcheck passed a bvalid without reset"; exit 1; fi
	@grep 's_axi_bvalid unknown' $(XCHECK)/broken/run.log
# ------------------------------------------------------------------------------
# Scan shift and clock balance
# ------------------------------------------------------------------------------

SCAN_ODB          ?= $(PLACE_ODB)
SCAN_REPORT       ?= $(BUILD_ROOT)/place/scan_chains.rpt
SCAN_SRAM         ?=
SCAN              := $(BUILD_ROOT)/scan_shift
BALANCE_ODB       ?= $(CTS_ODB)
BALANCE_SPEF_SLOW ?=
BALANCE_SPEF_FAST ?=
BALANCE_REFERENCE ?=
BALANCE           := $(BUILD_ROOT)/clock_balance

# SCAN_SRAM=1 also requires every SRAM disabled in shift. The option carries
# its own trailing space, so that the command line stays as it was without it.
scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh -o $(SCAN) -r $(SCAN_REPORT) $(if $(filter 1,$(SCAN_SRAM)),-m )$(SCAN_ODB)

# The check must reject a netlist with the scan input of one chain 3 flop cut,
# and a stitching report that gives chain 7 one flop too few.
scan-shift-broken: $(SCAN_ODB)
	@mkdir -p $(SCAN)/broken
	SCAN_ODB=$(SCAN_ODB) SCAN_OUTPUT=$(SCAN)/broken SCAN_REPORT=$(SCAN_REPORT) \
	    openroad -no_init -threads 1 -exit scripts/scan_netlist.tcl > $(SCAN)/broken/netlist.log 2>&1
	sed '/ scan_chain3_200 (/,/;/s/\.SCD([^)]*)/.SCD()/' $(SCAN)/broken/scan.v > $(SCAN)/broken/cut.v
	@if cmp -s $(SCAN)/broken/scan.v $(SCAN)/broken/cut.v; then echo "no scan input found to cut"; exit 1; fi
	@if scripts/scan_shift.sh -o $(SCAN)/broken -r $(SCAN_REPORT) -n $(SCAN)/broken/cut.v $(SCAN_ODB) \
	    > $(SCAN)/broken/cut.log; then echo "scan_shift passed a chain with a cut scan input"; exit 1; fi
	@grep -m 3 '^scan_shift: chain 3 ' $(SCAN)/broken/cut.log
	awk '$$1 == "chain" && $$2 == 7 { $$4 = $$4 - 1 } 1' $(SCAN_REPORT) > $(SCAN)/broken/short.rpt
	@if scripts/scan_shift.sh -o $(SCAN)/broken/short -r $(SCAN)/broken/short.rpt $(SCAN_ODB) \
	    > $(SCAN)/broken/short.log; then echo "scan_shift passed a chain 7 longer than reported"; exit 1; fi
	@grep 'FAIL chain 7 has' $(SCAN)/broken/short.log

# The SRAM check must reject a netlist in which scan_en enables the tap SRAM.
scan-shift-sram-broken: $(SCAN_ODB)
	@mkdir -p $(SCAN)/sram_broken
	SCAN_ODB=$(SCAN_ODB) SCAN_OUTPUT=$(SCAN)/sram_broken SCAN_REPORT=$(SCAN_REPORT) \
	    openroad -no_init -threads 1 -exit scripts/scan_netlist.tcl > $(SCAN)/sram_broken/netlist.log 2>&1 \
	    || (tail -20 $(SCAN)/sram_broken/netlist.log; exit 1)
	sed '/ \\u_sram_tap\.u_macro /,/;/s/\.A_MEN([^)]*)/.A_MEN(scan_en)/' $(SCAN)/sram_broken/scan.v \
	    > $(SCAN)/sram_broken/enabled.v
	@if cmp -s $(SCAN)/sram_broken/scan.v $(SCAN)/sram_broken/enabled.v; then \
	    echo "no A_MEN of u_sram_tap found"; exit 1; fi
	@if scripts/scan_shift.sh -m -o $(SCAN)/sram_broken -r $(SCAN_REPORT) -n $(SCAN)/sram_broken/enabled.v \
	    $(SCAN_ODB) > $(SCAN)/sram_broken/run.log; then echo "scan_shift passed an SRAM enabled in shift"; exit 1; fi
	@grep '^scan_shift: sram u_sram_tap.u_macro A_MEN 1 in shift cycle 1$$' $(SCAN)/sram_broken/run.log
	@grep '^scan_shift: FAILED, SRAM ' $(SCAN)/sram_broken/run.log

# BALANCE_REFERENCE names the clock-balance folder of an earlier build, whose
# mean insertions this one must keep. It carries its own trailing space too.
clock-balance: $(BALANCE_ODB)
	scripts/clock_balance.sh -o $(BALANCE) $(if $(BALANCE_REFERENCE),-c $(BALANCE_REFERENCE) )\
	    $(if $(BALANCE_SPEF_SLOW),-s $(BALANCE_SPEF_SLOW) -f $(BALANCE_SPEF_FAST)) $(BALANCE_ODB)

# The check must reject a copy with four buffers on the aclk root.
clock-balance-broken: $(BALANCE_ODB)
	@mkdir -p $(BALANCE)/broken
	BALANCE_ODB=$(BALANCE_ODB) BALANCE_BROKEN=$(BALANCE)/broken/broken.odb \
	    openroad -no_init -threads 1 -exit scripts/break_clock_balance.tcl > $(BALANCE)/broken/break.log 2>&1
	@if scripts/clock_balance.sh -o $(BALANCE)/broken $(BALANCE)/broken/broken.odb \
	    > $(BALANCE)/broken/run.log; then echo "clock_balance passed a delayed aclk root"; exit 1; fi
	@grep 'clock_balance_ps\|FAILED' $(BALANCE)/broken/run.log

# The insertion comparison must reject the same delayed aclk root against
# the unbroken database. Both are measured on the placement estimate, since
# the SPEF does not cover the added buffers. The reference may miss the
# aclk balance limit, which clock-balance checks, so only its errors stop
# the target.
clock-insertion-broken: $(BALANCE_ODB)
	@mkdir -p $(BALANCE)/insertion
	BALANCE_ODB=$(BALANCE_ODB) BALANCE_BROKEN=$(BALANCE)/insertion/broken.odb \
	    openroad -no_init -threads 1 -exit scripts/break_clock_balance.tcl > $(BALANCE)/insertion/break.log 2>&1 \
	    || (tail -20 $(BALANCE)/insertion/break.log; exit 1)
	scripts/clock_balance.sh -o $(BALANCE)/insertion/reference $(BALANCE_ODB) \
	    > $(BALANCE)/insertion/reference.log || [ $$? = 1 ] || (tail -20 $(BALANCE)/insertion/reference.log; exit 1)
	@if scripts/clock_balance.sh -o $(BALANCE)/insertion/broken -c $(BALANCE)/insertion/reference \
	    $(BALANCE)/insertion/broken.odb > $(BALANCE)/insertion/run.log; then \
	    echo "clock_balance passed an aclk insertion moved by four buffers"; exit 1; fi
	@grep 'clock_insertion_ps' $(BALANCE)/insertion/run.log
	@grep '^clock_balance: FAILED, aclk insertion is .* from the reference' $(BALANCE)/insertion/run.log

# ------------------------------------------------------------------------------
# IR-drop feed points
# ------------------------------------------------------------------------------

POWER         := $(BUILD_ROOT)/power
POWER_SOURCES := signoff/$(DESIGN).sources.toml

# The committed feed points must match the grid of the pdn stage.
power-sources: $(PDN_ODB)
	@mkdir -p $(POWER)
	POWER_ODB=$(PDN_ODB) POWER_SOURCES=$(POWER)/$(DESIGN).sources.toml \
	    openroad -no_init -threads 1 -exit scripts/power_sources.tcl > $(POWER)/sources.log 2>&1 \
	    || (tail -20 $(POWER)/sources.log; exit 1)
	@if ! diff $(POWER_SOURCES) $(POWER)/$(DESIGN).sources.toml > $(POWER)/sources.diff; then \
	    head -20 $(POWER)/sources.diff; echo "$(POWER_SOURCES) does not match the grid of $(PDN_ODB)"; exit 1; fi

# The comparison must reject a grid copy without one VDD strap. The copy
# keeps the name pdn.odb, so that only the points can differ.
power-sources-broken: $(PDN_ODB)
	@mkdir -p $(POWER)/broken
	POWER_ODB=$(PDN_ODB) POWER_BROKEN=$(POWER)/broken/pdn.odb \
	    openroad -no_init -threads 1 -exit scripts/break_power_sources.tcl > $(POWER)/broken/break.log 2>&1 \
	    || (tail -20 $(POWER)/broken/break.log; exit 1)
	POWER_ODB=$(POWER)/broken/pdn.odb POWER_SOURCES=$(POWER)/broken/$(DESIGN).sources.toml \
	    openroad -no_init -threads 1 -exit scripts/power_sources.tcl > $(POWER)/broken/sources.log 2>&1 \
	    || (tail -20 $(POWER)/broken/sources.log; exit 1)
	@if diff $(POWER_SOURCES) $(POWER)/broken/$(DESIGN).sources.toml > $(POWER)/broken/sources.diff; then \
	    echo "power-sources passed a grid without one VDD strap"; exit 1; fi
	@grep 'removed the VDD' $(POWER)/broken/break.log
	@grep -m 3 '^< ' $(POWER)/broken/sources.diff

# ==============================================================================
# Release 1.1: ECO on the routed 1.0 block
# ==============================================================================

ECO_ROOT    := build/$(DESIGN)_eco
ECO_SRC     := $(ECO_ROOT)/src
ECO_STAMPS  := $(ECO_ROOT)/stamps
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_eco.toml
ECO_PATCHES := eco/jd_axi_regs.patch eco/batumira_jd_tb.patch eco/events.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_V := $(ECO_ROOT)/synth/synth.v
ECO_CONES   := $(ECO_ROOT)/edit/cones.tcl
ECO_EDIT    := $(ECO_ROOT)/route/route.odb
ECO_REPAIR  := $(ECO_ROOT)/eco/eco.odb
ECO_GDS     := $(ECO_ROOT)/final/final.gds
ECO_FINAL   := $(ECO_ROOT)/final/final.odb
ECO_FINAL_V := $(ECO_ROOT)/final/final.v

.PHONY: eco-src eco-synth eco-edit eco-repair eco-final eco-signoff-ci

$(ECO_STAMPS)/src.sha: $(RTL) tb/batumira_jd_tb.sv $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/patched design.json flow/setup.tcl flow/synth.tcl FORCE
	$(stamp)

$(ECO_STAMPS)/cones.sha: $(ECO_SYNTH_V) $(SYNTH_V) eco/cones.py FORCE
	$(stamp)

$(ECO_STAMPS)/edit.sha: $(ECO_CONES) $(FINAL_ODB) $(BUILD_ROOT)/place/scan_chains.rpt flow/setup.tcl eco/edit.tcl FORCE
	$(stamp)

$(ECO_STAMPS)/eco.sha: $(ECO_EDIT) flow/setup.tcl flow/eco.tcl flow/extract.tcl constraints/func.sdc FORCE
	$(stamp)

$(ECO_STAMPS)/final.sha: $(ECO_REPAIR) flow/setup.tcl flow/finish.tcl flow/stream.py FORCE
	$(stamp)

# The 1.0 sources are copied and patched, so that rtl/ and tb/ stay as 1.0.
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# The whole patched copy, synthesized as 1.0 was, is the reference for
# equivalence and the source of the new logic. Its registers carry the
# names of the 1.0 synthesis, so only the changed cones differ.
eco-synth: $(ECO_SYNTH_V)
$(ECO_SYNTH_V): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(@D)
	BUILD_ROOT=$(ECO_ROOT) SYNTH_SOURCES="$(ECO_RTL)" $(YOSYS) flow/synth.tcl > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)

$(ECO_CONES): $(ECO_STAMPS)/cones.sha
	@mkdir -p $(@D)
	python3 eco/cones.py $(ECO_SYNTH_V) $(SYNTH_V) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    -o $@ > $(@D)/cones.log || (cat $(@D)/cones.log; exit 1)
	@cat $(@D)/cones.log

# The new cells go into the routed 1.0 block with every 1.0 cell locked, and
# only the new and touched nets are routed.
eco-edit: $(ECO_EDIT)
$(ECO_EDIT): $(ECO_STAMPS)/edit.sha
	@mkdir -p $(ECO_ROOT)/edit
	BUILD_ROOT=$(ECO_ROOT) ECO_START=$(FINAL_ODB) ECO_CONES=$(ECO_CONES) ECO_CHAINS=$(BUILD_ROOT)/place/scan_chains.rpt \
	    $(OPENROAD) eco/edit.tcl > $(ECO_ROOT)/edit/edit.log 2>&1 || (tail -20 $(ECO_ROOT)/edit/edit.log; exit 1)
	@cat $(ECO_ROOT)/edit/edit.rpt

# The new logic wired into the 1.0 block and not placed, for the planted fault
# of the sign-off configuration, which needs no layout.
.PHONY: eco-wired
eco-wired:
	@mkdir -p $(ECO_ROOT)/edit
	BUILD_ROOT=$(ECO_ROOT) ECO_START=$(FINAL_ODB) ECO_CONES=$(ECO_CONES) ECO_CHAINS=$(BUILD_ROOT)/place/scan_chains.rpt \
	    ECO_WIRED=$(ECO_ROOT)/edit/wired.odb $(OPENROAD) eco/edit.tcl > $(ECO_ROOT)/edit/wired.log 2>&1 \
	    || (tail -20 $(ECO_ROOT)/edit/wired.log; exit 1)

# The rounds are numbered on from those of 1.0, so that the buffers that
# they add get names of their own.
ECO_REPAIR_ROUNDS := 4:slow 5:fast 6:slow

eco-repair: $(ECO_REPAIR)
$(ECO_REPAIR): $(ECO_STAMPS)/eco.sha
	$(call repair_rounds,$(ECO_EDIT),$(ECO_REPAIR_ROUNDS))

eco-final: $(ECO_GDS)
$(ECO_GDS): $(ECO_STAMPS)/final.sha
	$(call finish_block,$(ECO_ROOT))
$(ECO_FINAL) $(ECO_FINAL_V): $(ECO_GDS)

eco-signoff-ci: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN)_eco.ci

# ------------------------------------------------------------------------------
# Own checks of the ECO layout
# ------------------------------------------------------------------------------

ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

.PHONY: eco-checks eco-check-floorplan-final eco-check-loops eco-loop-slack eco-reset-xcheck \
        eco-scan-shift eco-clock-balance eco-power-sources eco-antenna-gds

eco-checks: eco-check-floorplan-final eco-check-loops eco-loop-slack eco-reset-xcheck eco-scan-shift \
            eco-clock-balance eco-power-sources eco-antenna-gds

eco-check-floorplan-final: $(ECO_GDS)
	@mkdir -p $(ECO_ROOT)/check
	PLACED_ODB=$(ECO_FINAL) CHECK_REPORT=$(ECO_ROOT)/check/floorplan_final.rpt $(OPENROAD) scripts/check_floorplan.tcl

eco-check-loops: $(ECO_GDS)
	python3 scripts/check_loops.py $(ECO_FINAL_V) --report $(ECO_ROOT)/loops/check_loops.rpt

eco-loop-slack: $(ECO_GDS)
	@mkdir -p $(ECO_ROOT)/loops
	LOOP_NETLIST=$(ECO_FINAL_V) LOOP_SPEF=$(ECO_SPEF_SLOW) LOOP_REPORT=$(ECO_ROOT)/loops/loop_slack.rpt \
	    sta -no_init -no_splash -threads 4 -exit scripts/loop_slack.tcl

eco-reset-xcheck: $(ECO_SYNTH_V)
	scripts/reset_xcheck.sh -o $(ECO_ROOT)/reset_xcheck/rtl $(addprefix -r ,$(ECO_RTL))
	scripts/reset_xcheck.sh -o $(ECO_ROOT)/reset_xcheck/synth $(ECO_SYNTH_V)

# The chains of the ECO netlist, with the new registers in the register
# file's chain, against the stitching report that the ECO wrote
eco-scan-shift: $(ECO_GDS)
	scripts/scan_shift.sh -o $(ECO_ROOT)/scan_shift -r $(ECO_ROOT)/place/scan_chains.rpt $(ECO_FINAL)

eco-clock-balance: $(ECO_GDS)
	scripts/clock_balance.sh -o $(ECO_ROOT)/clock_balance \
	    $(if $(ECO_SPEF_SLOW),-s $(ECO_SPEF_SLOW) -f $(ECO_SPEF_FAST)) $(ECO_FINAL)

eco-antenna-gds: $(ECO_GDS)
	$(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(ECO_GDS) ANTENNA_OUT=$(ECO_ROOT)/antenna_gds

# The ECO leaves the grid as it is, so the committed feed points must match
# the grid of the ECO layout too. The header names the stage, so only the
# points are compared.
eco-power-sources: $(ECO_GDS)
	@mkdir -p $(ECO_ROOT)/power
	POWER_ODB=$(ECO_FINAL) POWER_SOURCES=$(ECO_ROOT)/power/$(DESIGN).sources.toml \
	    openroad -no_init -threads 1 -exit scripts/power_sources.tcl > $(ECO_ROOT)/power/sources.log 2>&1 \
	    || (tail -20 $(ECO_ROOT)/power/sources.log; exit 1)
	@grep -v '^#' $(POWER_SOURCES) > $(ECO_ROOT)/power/committed.points
	@grep -v '^#' $(ECO_ROOT)/power/$(DESIGN).sources.toml > $(ECO_ROOT)/power/eco.points
	@if ! diff $(ECO_ROOT)/power/committed.points $(ECO_ROOT)/power/eco.points > $(ECO_ROOT)/power/sources.diff; then \
	    head -20 $(ECO_ROOT)/power/sources.diff; echo "$(POWER_SOURCES) does not match the grid of $(ECO_FINAL)"; exit 1; fi

# ------------------------------------------------------------------------------
# Hand-off views of release 1.1
# ------------------------------------------------------------------------------

ECO_VIEWS     := $(ECO_ROOT)/views
ECO_READ_BACK := $(ECO_VIEWS)/read_back

.PHONY: eco-views eco-read-views

# The same generators as for 1.0, on the ECO database, in the same order of
# sessions: extraction, abstract with netlist and functional SDC, the scan
# shift SDC, and the Liberty models with their power figures.
eco-views: $(ECO_GDS)
	@mkdir -p $(ECO_VIEWS)/extract
	EXTRACT_ODB=$(ECO_FINAL) EXTRACT_DIR=$(ECO_VIEWS)/extract openroad -no_init -threads 1 -exit flow/extract.tcl \
	    > $(ECO_VIEWS)/extract/extract.log 2>&1 || (tail -20 $(ECO_VIEWS)/extract/extract.log; exit 1)
	mv $(ECO_VIEWS)/extract/fast.spef $(ECO_VIEWS)/$(DESIGN)_fast.spef
	mv $(ECO_VIEWS)/extract/slow.spef $(ECO_VIEWS)/$(DESIGN)_slow.spef
	rm -f $(ECO_VIEWS)/extract/nominal.spef
	BUILD_ROOT=$(ECO_ROOT) $(OPENROAD) flow/views.tcl > $(ECO_VIEWS)/views.log 2>&1 \
	    || (tail -20 $(ECO_VIEWS)/views.log; exit 1)
	BUILD_ROOT=$(ECO_ROOT) VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(ECO_VIEWS)/views_shift.log 2>&1 \
	    || (tail -20 $(ECO_VIEWS)/views_shift.log; exit 1)
	$(call write_models,$(ECO_ROOT),$(ECO_SIGNOFF_OUT))
	cp $(ECO_GDS) $(ECO_VIEWS)/$(DESIGN).gds

eco-read-views: eco-views
	@mkdir -p $(ECO_READ_BACK)
	BUILD_ROOT=$(ECO_ROOT) READ_STEP=netlist $(OPENROAD) scripts/read_views.tcl > $(ECO_READ_BACK)/netlist.log 2>&1 \
	    || (tail -20 $(ECO_READ_BACK)/netlist.log; exit 1)
	$(call read_timing,$(ECO_ROOT),$(ECO_SIGNOFF_OUT),$(ECO_READ_BACK))
	BUILD_ROOT=$(ECO_ROOT) SIGNOFF_RESULTS=$(ECO_SIGNOFF_OUT) $(OPENROAD) scripts/read_views.tcl \
	    > $(ECO_READ_BACK)/macro.log 2>&1 || (tail -40 $(ECO_READ_BACK)/macro.log; exit 1)
	@sed -n '/^Antenna data/,/^$$/p' $(ECO_VIEWS)/read_back.rpt
	@sed -n '/^Models against sign-off/,/^$$/p' $(ECO_VIEWS)/read_back.rpt
	@sed -n '/^Power/,/^$$/p' $(ECO_VIEWS)/read_back.rpt
	@tail -1 $(ECO_VIEWS)/read_back.rpt

# The read-back's failing cases on the views of release 1.1
.PHONY: $(addprefix eco-,$(READ_CASES))
$(addprefix eco-,$(READ_CASES)): eco-%: eco-read-views
	$(MAKE) --no-print-directory $* READ_CASE_BASE= BUILD_ROOT=$(ECO_ROOT) SIGNOFF_RESULTS=$(ECO_SIGNOFF_OUT)

# The cells that the ECO added, drawn apart on the 1.1 layout around them
.PHONY: eco-image
eco-image: $(ECO_GDS)
	tr '\n' ',' < $(ECO_ROOT)/final/lefs.txt | sed 's/,$$//' > $(ECO_ROOT)/final/lefs_list.txt
	klayout -zz -r scripts/layout_image.py -rd def_file=$(ECO_ROOT)/final/final.def \
	    -rd base_def=$(BUILD_ROOT)/final/final.def -rd lefs=$(ECO_ROOT)/final/lefs_list.txt \
	    -rd image=$(ECO_ROOT)/final/eco_cells.png

# ==============================================================================
# Release 2.0: the four-lane derivative batumira_jd4
# ==============================================================================

# The derivative is built by this Makefile, run in a copy of the project
# whose RTL, bench, flow and checks carry release 1.1's patches and those of
# jd4/, so that no 1.0 or 1.1 file changes. Its stages keep their content
# stamps, because the copy is made again only when a copied file changes.
JD4         := $(DESIGN)4
JD4_ROOT    := build/$(JD4)
JD4_SRC     := $(JD4_ROOT)/src
JD4_STAMPS  := $(JD4_ROOT)/stamps
JD4_PATCHES := $(ECO_PATCHES) jd4/batumira_jd4.patch jd4/batumira_jd4_tb.patch jd4/events_tb.patch jd4/flow.patch
JD4_COPY    := Makefile design.json rtl tb flow constraints scripts signoff tests
JD4_FILES   := $(shell find $(JD4_COPY) -type f)
JD4_SIGNOFF := signoff run signoff/$(JD4).toml
JD4_MAKE     = $(MAKE) --no-print-directory -C $(JD4_SRC) BUILD_ROOT=$(CURDIR)/$(JD4_ROOT) \
               SIGNOFF_RESULTS=$(CURDIR)/$(JD4_SIGNOFF_OUT)
JD4_ARGS    ?=

# Targets of the copy's Makefile, run on the derivative as jd4-TARGET
JD4_TARGETS := synth floorplan pdn place groute cts route eco final image check-floorplan \
               check-floorplan-broken check-floorplan-final check-floorplan-final-broken check-loops \
               check-loops-broken loop-slack reset-xcheck reset-xcheck-broken scan-shift scan-shift-broken \
               clock-balance clock-balance-broken power-sources power-sources-broken signoff-checks \
               scan-shift-sram-broken clock-insertion-broken power-split gate-enables gate-enables-broken \
               views read-views read-views-broken read-views-antenna-broken read-views-derate-broken \
               read-views-power-broken read-views-shift-power-broken read-views-scan-broken \
               antenna-gds antenna-gds-broken

.PHONY: jd4-src jd4-early jd4-signoff-ci jd4-signoff $(addprefix jd4-,$(JD4_TARGETS))

$(JD4_STAMPS)/src.sha: $(JD4_FILES) $(JD4_PATCHES) FORCE
	$(stamp)

jd4-src: $(JD4_SRC)/patched
$(JD4_SRC)/patched: $(JD4_STAMPS)/src.sha
	rm -rf $(JD4_SRC)
	@mkdir -p $(JD4_SRC)
	cp -r $(JD4_COPY) $(JD4_SRC)/
	@for patch in $(JD4_PATCHES); do patch -s -p1 -d $(JD4_SRC) < $$patch || exit 1; done
	@touch $@

$(addprefix jd4-,$(JD4_TARGETS)): jd4-%: $(JD4_SRC)/patched
	$(JD4_MAKE) $* $(JD4_ARGS)

jd4-early: jd4-place
	$(JD4_SIGNOFF) --early $(JD4_ROOT)/place/place.odb

jd4-signoff-ci: jd4-src
	$(JD4_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(JD4).ci

# The derivative's layout, its sign-off run and the project's own checks on
# it, which read the command's SPEF. Any failure fails the target.
JD4_SIGNOFF_OUT := build/signoff/$(JD4)
JD4_SIGNOFF_LOG := $(JD4_ROOT)/signoff.log
JD4_FINAL       := $(CURDIR)/$(JD4_ROOT)/final

jd4-signoff: jd4-final
	@status=0; \
	$(JD4_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(JD4_SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) \
	    < /dev/null > $(JD4_SIGNOFF_LOG) 2>&1 || status=1; \
	tail -40 $(JD4_SIGNOFF_LOG); \
	slow=$$(ls $(CURDIR)/$(JD4_SIGNOFF_OUT)/parasitics/slow*.spef 2>/dev/null | head -1); \
	fast=$$(ls $(CURDIR)/$(JD4_SIGNOFF_OUT)/parasitics/fast*.spef 2>/dev/null | head -1); \
	$(MAKE) -k --no-print-directory jd4-signoff-checks JD4_ARGS="LOOP_NETLIST=$(JD4_FINAL)/final.v \
	    LOOP_SPEF=$$slow SCAN_ODB=$(JD4_FINAL)/final.odb BALANCE_ODB=$(JD4_FINAL)/final.odb \
	    BALANCE_SPEF_SLOW=$$slow BALANCE_SPEF_FAST=$$fast" || status=1; \
	exit $$status

# ==============================================================================
# Release 2.1: power recovery of the four-lane block, batumira_jd4-lp
# ==============================================================================

# Release 2.1 is built as 2.0 is, in a copy that carries the 2.0 patches and
# two of its own: the RTL patch and the flow patch in jd4/. Its top level
# keeps the name batumira_jd4, and only its build folder and sign-off name
# differ. The clock balance of 2.0 in the same build is the reference for
# its insertion.
JD4LP         := $(JD4)_lp
JD4LP_ROOT    := build/$(JD4LP)
JD4LP_SRC     := $(JD4LP_ROOT)/src
JD4LP_STAMPS  := $(JD4LP_ROOT)/stamps
JD4LP_PATCHES := $(JD4_PATCHES) jd4/batumira_jd4_lp.patch jd4/flow_lp.patch
JD4LP_SIGNOFF := signoff run signoff/$(JD4LP).toml
JD4LP_SIGNOFF_OUT := build/signoff/$(JD4)-lp
JD4LP_MAKE     = $(MAKE) --no-print-directory -C $(JD4LP_SRC) BUILD_ROOT=$(CURDIR)/$(JD4LP_ROOT) \
                 SIGNOFF_RESULTS=$(CURDIR)/$(JD4LP_SIGNOFF_OUT) BALANCE_REFERENCE=$(CURDIR)/$(JD4_ROOT)/clock_balance \
                 SCAN_SRAM=1
JD4LP_ARGS    ?=

.PHONY: jd4lp-src jd4lp-early jd4lp-signoff-ci jd4lp-signoff $(addprefix jd4lp-,$(JD4_TARGETS))

$(JD4LP_STAMPS)/src.sha: $(JD4_FILES) $(JD4LP_PATCHES) FORCE
	$(stamp)

jd4lp-src: $(JD4LP_SRC)/patched
$(JD4LP_SRC)/patched: $(JD4LP_STAMPS)/src.sha
	rm -rf $(JD4LP_SRC)
	@mkdir -p $(JD4LP_SRC)
	cp -r $(JD4_COPY) $(JD4LP_SRC)/
	@for patch in $(JD4LP_PATCHES); do patch -s -p1 -d $(JD4LP_SRC) < $$patch || exit 1; done
	@touch $@

$(addprefix jd4lp-,$(JD4_TARGETS)): jd4lp-%: $(JD4LP_SRC)/patched
	$(JD4LP_MAKE) $* $(JD4LP_ARGS)

jd4lp-early: jd4lp-place
	$(JD4LP_SIGNOFF) --early $(JD4LP_ROOT)/place/place.odb

jd4lp-signoff-ci: jd4lp-src
	$(JD4LP_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(JD4)-lp.ci

# The layout, its sign-off run and the project's own checks, as for 2.0. The
# frozen pins and outline are those of the 2.0 layout in the same build.
JD4LP_SIGNOFF_LOG := $(JD4LP_ROOT)/signoff.log
JD4LP_FINAL       := $(CURDIR)/$(JD4LP_ROOT)/final

jd4lp-signoff: jd4lp-final jd4-final
	@status=0; \
	$(JD4LP_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(JD4LP_SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) \
	    < /dev/null > $(JD4LP_SIGNOFF_LOG) 2>&1 || status=1; \
	tail -40 $(JD4LP_SIGNOFF_LOG); \
	slow=$$(ls $(CURDIR)/$(JD4LP_SIGNOFF_OUT)/parasitics/slow*.spef 2>/dev/null | head -1); \
	fast=$$(ls $(CURDIR)/$(JD4LP_SIGNOFF_OUT)/parasitics/fast*.spef 2>/dev/null | head -1); \
	$(MAKE) -k --no-print-directory jd4lp-signoff-checks jd4lp-scan-shift-sram-broken jd4lp-clock-insertion-broken \
	    JD4LP_ARGS="LOOP_NETLIST=$(JD4LP_FINAL)/final.v LOOP_SPEF=$$slow SCAN_ODB=$(JD4LP_FINAL)/final.odb \
	    BALANCE_ODB=$(JD4LP_FINAL)/final.odb BALANCE_SPEF_SLOW=$$slow BALANCE_SPEF_FAST=$$fast" || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Power by group, clock domain and module
# ------------------------------------------------------------------------------

# The workload power of any database of the block at the typical corner, on
# the activity of a sign-off run, with the placement estimate or SPLIT_SPEF.
# The clock nets take the rate of their root, scaled at each gate by the
# share of cycles in which it is open.
SPLIT_ODB     ?= $(CTS_ODB)
SPLIT_RESULTS ?= $(SIGNOFF_RESULTS)
SPLIT_SPEF    ?=
SPLIT_OUTPUT  ?= $(BUILD_ROOT)/power_split

.PHONY: power-split
power-split: $(SPLIT_ODB)
	@mkdir -p $(SPLIT_OUTPUT)
	SPLIT_ODB=$(SPLIT_ODB) SPLIT_ACTIVITY=$(SPLIT_RESULTS)/activity/activity.tcl SPLIT_PORTS=$(SPLIT_RESULTS)/power/ports.sdc \
	    SPLIT_SPEF=$(SPLIT_SPEF) SPLIT_OUTPUT=$(SPLIT_OUTPUT) openroad -no_init -threads 4 -exit scripts/power_split.tcl \
	    > $(SPLIT_OUTPUT)/power_split.log 2>&1 || (tail -20 $(SPLIT_OUTPUT)/power_split.log; exit 1)
	@cat $(SPLIT_OUTPUT)/power_split.rpt

# ------------------------------------------------------------------------------
# Load-enable duty of the register banks
# ------------------------------------------------------------------------------

# The workload run of the bench on the RTL of each four-lane release, with a
# counter on every register bank's enable
.PHONY: jd4-enable-duty jd4lp-enable-duty
jd4-enable-duty: jd4-src
	scripts/enable_duty.sh -j jd4/design.json -o $(JD4_ROOT)/enable_duty $(JD4_SRC)

jd4lp-enable-duty: jd4lp-src
	scripts/enable_duty.sh -j jd4/design_lp.json -o $(JD4LP_ROOT)/enable_duty $(JD4LP_SRC)

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------

# Setup slack of every gate's enable at the slow corner, on the sign-off SPEF
# when GATE_SPEF names it. The check must reject the layout under a 2 ns clk.
GATE_NETLIST ?= $(FINAL_V)
GATE_SPEF    ?=
GATES        := $(BUILD_ROOT)/gates

.PHONY: gate-enables gate-enables-broken
gate-enables: $(GATE_NETLIST)
	GATE_NETLIST=$(GATE_NETLIST) GATE_SPEF=$(GATE_SPEF) GATE_REPORT=$(GATES)/gate_enables.rpt \
	    sta -no_init -no_splash -threads 4 -exit scripts/gate_enables.tcl

gate-enables-broken: $(GATE_NETLIST)
	@mkdir -p $(GATES)/broken
	sed 's/-period 8.138  -waveform {0 4.069}/-period 2.0 -waveform {0 1.0}/' constraints/func.sdc > $(GATES)/broken/func.sdc
	@if cmp -s constraints/func.sdc $(GATES)/broken/func.sdc; then echo "no clk period found to change"; exit 1; fi
	@if GATE_NETLIST=$(GATE_NETLIST) GATE_SPEF=$(GATE_SPEF) GATE_SDC=$(GATES)/broken/func.sdc \
	    GATE_REPORT=$(GATES)/broken/gate_enables.rpt sta -no_init -no_splash -threads 4 -exit scripts/gate_enables.tcl \
	    > $(GATES)/broken/run.log 2>&1; then echo "gate_enables passed a 2 ns clk"; exit 1; fi
	@grep 'gate_enables: FAILED' $(GATES)/broken/run.log

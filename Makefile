# ============================================================================
# Makefile : synthesis and physical design of Pavia-TNE
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME       ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit

RTL      := rtl/tne_pkg.sv $(filter-out rtl/tne_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Units of the top level alone: the partition's netlist does not depend on
# them, so a change there leaves the routed partition as it is.
TOP_ONLY_RTL := rtl/tne_top.sv rtl/tne_apb.sv rtl/tne_ibc.sv rtl/tne_ib_half.sv \
                rtl/tne_obc.sv rtl/tne_ob_half.sv rtl/tne_tap.sv rtl/tne_rst_tree.sv
LINK_RTL := $(filter-out $(TOP_ONLY_RTL),$(RTL))
SETTINGS := flow/settings.tcl
COMMON   := flow/settings.tcl flow/common.tcl

.PHONY: all model ci-flow synth-link floorplan-link pdn-link global-place-link place-link cts-link global-route-link route-link eco-link slew-eco-link final-link gds-link views-link \
        synth-top floorplan-top pdn-top global-place-top place-top cts-top global-route-top route-top eco-top drc-eco-top final-top gds-top views clean-link clean-top FORCE

all: place-link floorplan-top

# ---------------------------------------------------------------- stamps
# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so a stage reruns on new content, never on a date.
define stamp
	@mkdir -p $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log; a failure prints the log's end.
define run
	@echo "== $(1) $(2)"
	@DESIGN=$(1) $(3) > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }
endef

# ---------------------------------------------------------------- link partition
# The hand-off comes from the timing ECO on the routed partition
LINK_FINAL_STAGE ?= eco

LINK     := build/tne_link
LINK_SDC := $(wildcard flow/constraints/tne_link.*.sdc)

$(LINK)/synth.stamp: $(LINK_RTL) flow/synth.tcl $(SETTINGS) flow/tne_link.tcl FORCE
	$(stamp)
$(LINK)/synth.v: $(LINK)/synth.stamp
	$(call run,tne_link,synth,$(YOSYS) -c flow/synth.tcl)

$(LINK)/floorplan.stamp: $(LINK)/synth.v flow/link_floorplan.tcl $(COMMON) flow/tne_link.tcl FORCE
	$(stamp)
$(LINK)/floorplan.odb: $(LINK)/floorplan.stamp
	$(call run,tne_link,floorplan,$(OPENROAD) flow/link_floorplan.tcl)

$(LINK)/pdn.stamp: $(LINK)/floorplan.odb flow/link_pdn.tcl $(COMMON) flow/tne_link.tcl FORCE
	$(stamp)
$(LINK)/pdn.odb: $(LINK)/pdn.stamp
	$(call run,tne_link,pdn,$(OPENROAD) flow/link_pdn.tcl)

$(LINK)/global_place.stamp: $(LINK)/pdn.odb flow/global_place.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/global_place.odb: $(LINK)/global_place.stamp
	$(call run,tne_link,global_place,$(OPENROAD) flow/global_place.tcl)

$(LINK)/place.stamp: $(LINK)/global_place.odb flow/place.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/place.odb: $(LINK)/place.stamp
	$(call run,tne_link,place,$(OPENROAD) flow/place.tcl)

$(LINK)/cts.stamp: $(LINK)/place.odb flow/cts.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/cts.odb: $(LINK)/cts.stamp
	$(call run,tne_link,cts,$(OPENROAD) flow/cts.tcl)

$(LINK)/global_route.stamp: $(LINK)/cts.odb flow/global_route.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/global_route.odb: $(LINK)/global_route.stamp
	$(call run,tne_link,global_route,$(OPENROAD) flow/global_route.tcl)

$(LINK)/route.stamp: $(LINK)/global_route.odb flow/detail_route.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/route.odb: $(LINK)/route.stamp
	$(call run,tne_link,route,$(OPENROAD) flow/detail_route.tcl)

$(LINK)/eco.stamp: $(LINK)/route.odb flow/extract.tcl flow/eco.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/eco.odb: $(LINK)/eco.stamp
	$(call run,tne_link,extract,env STAGE=route $(OPENROAD) flow/extract.tcl)
	$(call run,tne_link,eco,$(OPENROAD) flow/eco.tcl)

# A buffer ECO for the slews that the swaps cannot mend, under trial and
# not yet in the hand-off: make final-link LINK_FINAL_STAGE=slew_eco. Its
# log is line-buffered, since the stage reads it back for DRT-1231.
$(LINK)/slew_eco.stamp: $(LINK)/eco.odb flow/slew_eco.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/slew_eco.odb: $(LINK)/slew_eco.stamp
	$(call run,tne_link,slew_eco,stdbuf -oL -eL $(OPENROAD) flow/slew_eco.tcl)

$(LINK)/final.stamp: $(LINK)/$(LINK_FINAL_STAGE).odb flow/final.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/final.odb: $(LINK)/final.stamp
	$(call run,tne_link,final,env FINAL_STAGE=$(LINK_FINAL_STAGE) $(OPENROAD) flow/final.tcl)

$(LINK)/final.gds: $(LINK)/final.odb flow/gds.sh
	$(call run,tne_link,gds,flow/gds.sh)

# The stage that the views come from is set in the partition's settings.
# LINK_VIEW_STAGE=cts on the command line lets the top start before the
# partition is routed.
LINK_VIEW_STAGE ?= $(shell sed -n 's/^set view_stage *//p' flow/tne_link.tcl)

$(LINK)/views.stamp: $(LINK)/$(LINK_VIEW_STAGE).odb flow/views.tcl $(COMMON) flow/tne_link.tcl $(LINK_SDC) FORCE
	$(stamp)
$(LINK)/tne_link.lef: $(LINK)/views.stamp
	$(call run,tne_link,views_slow,env CORNER=slow VIEW_STAGE=$(LINK_VIEW_STAGE) $(OPENROAD) flow/views.tcl)
	$(call run,tne_link,views_fast,env CORNER=fast VIEW_STAGE=$(LINK_VIEW_STAGE) $(OPENROAD) flow/views.tcl)
	$(call run,tne_link,views_typical,env CORNER=typical VIEW_STAGE=$(LINK_VIEW_STAGE) $(OPENROAD) flow/views.tcl)
$(LINK)/tne_link_%.lib: $(LINK)/tne_link.lef ;

LINK_VIEWS := $(LINK)/tne_link.lef $(LINK)/tne_link_slow.lib $(LINK)/tne_link_fast.lib

views-link:        $(LINK_VIEWS)
synth-link:        $(LINK)/synth.v
floorplan-link:    $(LINK)/floorplan.odb
pdn-link:          $(LINK)/pdn.odb
global-place-link: $(LINK)/global_place.odb
place-link:        $(LINK)/place.odb
cts-link:          $(LINK)/cts.odb
global-route-link: $(LINK)/global_route.odb
route-link:        $(LINK)/route.odb
eco-link:          $(LINK)/eco.odb
slew-eco-link:     $(LINK)/slew_eco.odb
final-link:        $(LINK)/final.odb
gds-link:          $(LINK)/final.gds

# CI: the partition through global placement, then the flow's checks
ci-flow: $(LINK)/global_place.odb flow/checks.tcl
	$(call run,tne_link,checks,env STAGE=global_place $(OPENROAD) flow/checks.tcl)
	@cat $(LINK)/reports/checks.txt

# ---------------------------------------------------------------- top level
TOP     := build/tne_top
TOP_SDC := $(wildcard flow/constraints/tne_top.*.sdc)

$(TOP)/synth.stamp: $(RTL) flow/synth.tcl $(SETTINGS) flow/tne_top.tcl FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run,tne_top,synth,$(YOSYS) -c flow/synth.tcl)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(LINK_VIEWS) flow/top_floorplan.tcl $(COMMON) flow/tne_top.tcl FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run,tne_top,floorplan,$(OPENROAD) flow/top_floorplan.tcl)

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb flow/top_pdn.tcl $(COMMON) flow/tne_top.tcl FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run,tne_top,pdn,$(OPENROAD) flow/top_pdn.tcl)

$(TOP)/global_place.stamp: $(TOP)/pdn.odb $(LINK_VIEWS) flow/global_place.tcl $(COMMON) flow/tne_top.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	$(call run,tne_top,global_place,$(OPENROAD) flow/global_place.tcl)

$(TOP)/place.stamp: $(TOP)/global_place.odb $(LINK_VIEWS) flow/place.tcl $(COMMON) flow/tne_top.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run,tne_top,place,$(OPENROAD) flow/place.tcl)

$(TOP)/cts.stamp: $(TOP)/place.odb $(LINK_VIEWS) flow/top_cts.tcl flow/top_timing.tcl $(COMMON) flow/tne_top.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run,tne_top,cts,$(OPENROAD) flow/top_cts.tcl)

$(TOP)/global_route.stamp: $(TOP)/cts.odb flow/top_global_route.tcl flow/top_routing.tcl flow/top_timing.tcl $(COMMON) flow/tne_top.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(call run,tne_top,global_route,$(OPENROAD) flow/top_global_route.tcl)

$(TOP)/route.stamp: $(TOP)/global_route.odb flow/top_detail_route.tcl flow/top_route_prep.tcl flow/top_routing.tcl flow/top_timing.tcl $(COMMON) flow/tne_top.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run,tne_top,route,$(OPENROAD) flow/top_detail_route.tcl)

# The top's last setup misses take the partition's flavour-swap ECO, and
# the router's last markers against a supply via take the via ECO
TOP_FINAL_STAGE ?= drc_eco

$(TOP)/eco.stamp: $(TOP)/route.odb flow/extract.tcl flow/eco.tcl $(COMMON) flow/tne_top.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run,tne_top,extract,env STAGE=route $(OPENROAD) flow/extract.tcl)
	$(call run,tne_top,eco,$(OPENROAD) flow/eco.tcl)

$(TOP)/drc_eco.stamp: $(TOP)/eco.odb flow/drc_eco.tcl flow/drc_check.tcl $(COMMON) flow/tne_top.tcl FORCE
	$(stamp)
$(TOP)/drc_eco.odb: $(TOP)/drc_eco.stamp
	$(call run,tne_top,drc_eco,$(OPENROAD) flow/drc_eco.tcl)
	$(call run,tne_top,drc_check,$(OPENROAD) flow/drc_check.tcl)

$(TOP)/final.stamp: $(TOP)/$(TOP_FINAL_STAGE).odb flow/final.tcl $(COMMON) flow/tne_top.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run,tne_top,final,env FINAL_STAGE=$(TOP_FINAL_STAGE) $(OPENROAD) flow/final.tcl)

$(TOP)/final.gds: $(TOP)/final.odb $(LINK)/final.gds flow/gds.sh
	$(call run,tne_top,gds,env HARDENED_BLOCKS=tne_link flow/gds.sh)

synth-top:        $(TOP)/synth.v
floorplan-top:    $(TOP)/floorplan.odb
pdn-top:          $(TOP)/pdn.odb
global-place-top: $(TOP)/global_place.odb
place-top:        $(TOP)/place.odb
cts-top:          $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top:        $(TOP)/route.odb
eco-top:          $(TOP)/eco.odb
drc-eco-top:      $(TOP)/drc_eco.odb
final-top:        $(TOP)/final.odb
gds-top:          $(TOP)/final.gds

# ---------------------------------------------------------------- PHY views
# Budget models of the PHY interface for chip integration, one pair of
# Liberty files a corner
.PHONY: phy-views
phy-views: scripts/phy_views.py signoff/tne_top.limits.toml $(SETTINGS)
	python3 scripts/phy_views.py --out build/phy_views

# ---------------------------------------------------------------- hand-off views
# Every view of both levels in one folder, from the final databases of a
# build, which may be another checkout's (VIEWS_FROM). Its inputs are named
# by absolute path, so that they never match the stage rules above, which
# name them relative to the checkout, and no stage is rebuilt from here.
VIEWS_FROM    ?= build
VIEWS_OUT     ?= build/views
PHY_VIEWS     ?= $(VIEWS_FROM)/phy_views
VIEWS_THREADS ?= 2

FROM      := $(abspath $(VIEWS_FROM))
CORNERS   := slow fast typical
MODE_SDC  := $(wildcard flow/constraints/*.sdc)

VIEW_FILES := $(foreach level,tne_link tne_top,$(addprefix $(VIEWS_OUT)/$(level),.gds .lef .v .spef $(CORNERS:%=_%.lib))) \
              $(MODE_SDC:flow/constraints/%=$(VIEWS_OUT)/%)

define view_session
	@mkdir -p $(VIEWS_OUT)/logs
	@echo "== $(1) view $(2)"
	@DESIGN=$(1) VIEW=$(2) VIEWS_FROM=$(FROM) VIEWS_OUT=$(VIEWS_OUT) VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(OPENROAD) flow/handoff_views.tcl > $(VIEWS_OUT)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -30 $(VIEWS_OUT)/logs/$(1)_$(2).log; exit 1; }
endef

$(FROM)/%:
	@echo "views: $@ is missing, so that level has not been built to GDS (make gds-top)"
	@exit 1

# Streamed, written and extracted by the flow
$(VIEWS_OUT)/%.gds: $(FROM)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_OUT)/%.v: $(FROM)/%/final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_OUT)/%.spef: $(FROM)/%/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_OUT)/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The partition's views are the ones that the top was built with
$(VIEWS_OUT)/tne_link.lef: $(FROM)/tne_link/tne_link.lef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_OUT)/tne_link_%.lib: $(FROM)/tne_link/tne_link_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/tne_top.lef: $(FROM)/tne_top/final.odb flow/handoff_views.tcl
	$(call view_session,tne_top,lef)
$(VIEWS_OUT)/tne_top_%.lib: $(FROM)/tne_top/final.odb $(FROM)/tne_top/final.spef $(VIEWS_OUT)/tne_link_%.lib \
                            flow/handoff_views.tcl $(TOP_SDC)
	$(call view_session,tne_top,$*)

# The PHY timing views come from their own generator and are only copied
views: $(VIEW_FILES)
	@if ! ls $(PHY_VIEWS)/*.lib > /dev/null 2>&1; then \
	  echo "views: no PHY timing views in $(PHY_VIEWS); write them first (scripts/phy_views)"; \
	  exit 1; \
	fi
	cp $(PHY_VIEWS)/*.lib $(VIEWS_OUT)/
	@echo "== views in $(VIEWS_OUT)"

# ---------------------------------------------------------------- sign-off
# Both levels to GDS, the signoff command on each, the project's own checks
# of what signoff does not judge, then the hand-off views. Every step runs,
# and the target fails at the end if any of them did.
.PHONY: signoff
signoff: $(LINK)/final.gds $(LINK_VIEWS) $(TOP)/final.gds
	@failed=0; \
	signoff run signoff/tne_link.toml || failed=1; \
	signoff run signoff/tne_top.toml || failed=1; \
	scripts/utilization $(LINK)/floorplan.odb $(LINK)/final.odb $(TOP)/final.odb || failed=1; \
	scripts/slvt_share $(LINK)/final.odb $(TOP)/final.odb || failed=1; \
	scripts/clock_trees --spef $(LINK)/final.spef $(LINK)/final.odb || failed=1; \
	scripts/clock_trees --spef $(TOP)/final.spef --link-spef $(LINK)/final.spef $(TOP)/final.odb $(LINK)/final.odb || failed=1; \
	scripts/flat_timing $(TOP)/final.v $(TOP)/final.spef $(LINK)/final.v $(LINK)/final.spef || failed=1; \
	scripts/phy_timing $(TOP)/final.v $(TOP)/final.spef $(LINK)/final.v $(LINK)/final.spef || failed=1; \
	scripts/gray_report tne_link $(LINK)/final.odb $(LINK)/final.spef || failed=1; \
	scripts/gray_report tne_top $(TOP)/final.v $(TOP)/final.spef $(LINK)/final.v $(LINK)/final.spef || failed=1; \
	scripts/scan_shift.sh --stage final tne_link tne_top || failed=1; \
	scripts/xcheck.sh || failed=1; \
	$(MAKE) --no-print-directory phy-views views || failed=1; \
	exit $$failed

# ---------------------------------------------------------------- protocol models
model:
	$(MAKE) -C model

# ---------------------------------------------------------------- clean
clean-link:
	rm -rf $(LINK)
clean-top:
	rm -rf $(TOP)

FORCE:

# ----------------------------------------------------------------------
# top.mk    Cluster top flow, included by the Makefile
# ----------------------------------------------------------------------

.PHONY: synth-top floorplan-top place-top check-top-floorplan early-top cts-top grt-top route-top swap-top hold-top eco-top \
        final-top gds-top signoff-top

TOP       ?= build/hxu_top
TOP_SETUP := flow/hxu_top/setup.tcl
# The stages read the functional SDC only; the shift-mode one is read by
# sign-off and the own checks
TOP_SDC   := constraints/hxu_top.func.sdc
TOP_ENV   := DESIGN=hxu_top BUILD_DIR=$(TOP)

# The partition is a black box here, read as its abstract. Synthesis,
# floorplan and placement need only its pins, outline and obstructions,
# which the placed partition's views already hold, so the top starts
# before the partition is routed. The clock tree and every stage after it
# read the routed views, whose clock latency the tree is balanced to.
# Either variable can point at another set of views with the same names.
TOP_RTL          := $(filter-out rtl/hxu_halo.sv,$(RTL_FILES))
HALO_VIEWS       ?= $(HALO)/abstract
HALO_EARLY_VIEWS ?= $(HALO)/abstract_place
HALO_LEF         := $(HALO_VIEWS)/hxu_halo.lef
export HALO_VIEWS HALO_EARLY_VIEWS

TOP_SYNTH_IN     := $(TOP_RTL) flow/hxu_top/synth.tcl flow/lib/clock_gate_map.v $(FLOW_LIB) \
                    $(TOP_SETUP) $(HALO_EARLY_VIEWS)/hxu_halo_slow.lib
TOP_FLOORPLAN_IN := flow/hxu_top/floorplan.tcl flow/hxu_top/regions.tcl flow/lib/scan.tcl $(FLOW_LIB) \
                    $(TOP_SETUP) $(TOP_SDC) $(HALO_EARLY_VIEWS)/hxu_halo.lef
TOP_PLACE_IN     := flow/hxu_top/place.tcl flow/hxu_top/regions.tcl flow/lib/scan.tcl $(FLOW_LIB) $(TOP_SETUP) $(TOP_SDC) \
                    $(HALO_EARLY_VIEWS)/hxu_halo_slow.lib $(HALO_EARLY_VIEWS)/hxu_halo_fast.lib
TOP_STAGE_IN     := flow/hxu_top/stage.tcl flow/hxu_top/regions.tcl flow/lib/backend.tcl $(FLOW_LIB) $(TOP_SETUP) $(TOP_SDC) \
                    $(HALO_VIEWS)/hxu_halo.lef $(HALO_VIEWS)/hxu_halo_slow.lib $(HALO_VIEWS)/hxu_halo_fast.lib
TOP_CLOCK_IN        := flow/hxu_top/clock.tcl flow/lib/clock_tree.tcl $(TOP_STAGE_IN)
TOP_GLOBAL_ROUTE_IN := flow/hxu_top/global_route.tcl flow/lib/clock_tree.tcl $(TOP_STAGE_IN)
TOP_ROUTE_IN        := flow/hxu_top/route.tcl $(TOP_STAGE_IN)
TOP_ECO_IN          := flow/hxu_top/eco.tcl flow/hxu_top/eco_route.tcl flow/lib/eco_route.tcl flow/lib/eco.tcl \
                       $(TOP_STAGE_IN)
TOP_SWAP_IN         := flow/hxu_top/swap.tcl flow/lib/swap.tcl flow/lib/eco.tcl $(TOP_STAGE_IN)
TOP_HOLD_IN         := flow/hxu_top/hold.tcl flow/hxu_top/hold_route.tcl flow/lib/eco.tcl $(TOP_STAGE_IN)
TOP_FINISH_IN       := flow/hxu_top/finish.tcl flow/hxu_top/abutment.tcl flow/hxu_top/supply.tcl $(TOP_STAGE_IN)

$(TOP)/stamps/%: FORCE
	$(call stamp,$(TOP_$(shell echo $* | tr a-z A-Z)_IN))

$(TOP)/synth/hxu_top.v: $(HALO_EARLY_VIEWS)/hxu_halo.lef $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(TOP)/logs/synth.log -c flow/hxu_top/synth.tcl > /dev/null

$(TOP)/floorplan.odb: $(TOP)/synth/hxu_top.v $(TOP)/stamps/floorplan
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/hxu_top/floorplan.tcl > $(TOP)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/logs/floorplan.log; exit 1; }

$(TOP)/place.odb: $(TOP)/floorplan.odb $(TOP)/stamps/place
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/hxu_top/place.tcl > $(TOP)/logs/place.log 2>&1 \
	  || { tail -20 $(TOP)/logs/place.log; exit 1; }

# One OpenROAD session a stage, each from the database of the one before
define top_stage
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/hxu_top/$(1).tcl > $(TOP)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP)/logs/$(1).log; exit 1; }
endef

# The routed views before the stamp that hashes them
$(TOP)/stamps/clock: $(HALO_LEF)

$(TOP)/cts.odb: $(HALO_LEF) $(TOP)/place.odb $(TOP)/stamps/clock
	$(call top_stage,clock)

$(TOP)/grt.odb: $(TOP)/cts.odb $(TOP)/stamps/global_route
	$(call top_stage,global_route)

$(TOP)/route.odb: $(TOP)/grt.odb $(TOP)/stamps/route
	$(call top_stage,route)

# Slew, setup and hold repair on the routed top, then detailed routes of
# the changed nets, one session each (as the partition's ECO stage).
# Where the routed top needs no repair the edit writes eco.odb itself.
$(TOP)/eco.odb: $(TOP)/route.odb $(TOP)/stamps/eco
	$(call top_stage,eco)
	@if [ ! -e $(TOP)/eco.odb ]; then $(MAKE) --no-print-directory top-eco-passes; fi

.PHONY: top-eco-passes
top-eco-passes:
	$(call eco_passes,$(TOP_ENV),$(TOP),hxu_top)

# Threshold-voltage swaps for what the ECO left, which keep every wire
$(TOP)/swap.odb: $(TOP)/eco.odb $(TOP)/stamps/swap
	$(call top_stage,swap)

# Slew repair and delay cells for the hold misses that the swap left,
# then detailed routes of the whole top, one a session. Where the swapped
# top misses neither hold nor a slew limit the edit writes hold.odb itself.
HOLD_PASSES ?= 5
$(TOP)/hold.odb: $(TOP)/swap.odb $(TOP)/stamps/hold
	$(call top_stage,hold)
	@if [ ! -e $(TOP)/hold.odb ]; then $(MAKE) --no-print-directory top-hold-passes; fi

.PHONY: top-hold-passes
top-hold-passes:
	@for pass in $$(seq 1 $(HOLD_PASSES)); do \
	  $(TOP_ENV) $(OPENROAD) -no_init -exit flow/hxu_top/hold_route.tcl > $(TOP)/logs/hold_route_$$pass.log 2>&1 \
	    || { tail -20 $(TOP)/logs/hold_route_$$pass.log; exit 1; }; \
	  [ -e $(TOP)/hold.continue ] || exit 0; \
	done; \
	echo "hold route: no result after $(HOLD_PASSES) passes"; exit 1

$(TOP)/final/hxu_top.odb: $(TOP)/hold.odb $(TOP)/stamps/finish
	$(call top_stage,finish)

# The partitions' layout comes from their own stream, the register files
# stay empty cells; the dates are cleared as in the partition's stream
$(TOP)/final/hxu_top.gds: $(TOP)/final/hxu_top.odb $(HALO)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TOP)/final/klayout.lyt --reference-dir $(TOP)/final \
	  --lef-files $(KIT_LEFS) $(HALO_VIEWS)/hxu_halo.lef
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=hxu_top \
	  -rd in_def=$(TOP)/final/hxu_top.def -rd in_files="$(KIT_GDS) $(HALO)/final.gds" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/gds.log; rm -f $@; exit 1; }
	python3 scripts/gds_zero_dates.py $@ >> $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; rm -f $@; exit 1; }

$(TOP)/reports/layout.png: $(TOP)/final/hxu_top.gds
	$(KLAYOUT) -zz -r scripts/layout_png.py -rd def=$(TOP)/final/hxu_top.def \
	  -rd lefs="$(KIT_LEFS) $(HALO_VIEWS)/hxu_halo.lef" -rd layers="M2 M3 M4 M5 M6 M7" -rd png=$@

cts-top: $(TOP)/cts.odb
	@cat $(TOP)/reports/cts.summary.txt

grt-top: $(TOP)/grt.odb
	@cat $(TOP)/reports/grt.summary.txt

route-top: $(TOP)/route.odb

swap-top: $(TOP)/swap.odb
	@cat $(TOP)/reports/swap.before_after.txt

hold-top: $(TOP)/hold.odb
	@cat $(TOP)/reports/hold.before_after.txt

eco-top: $(TOP)/eco.odb
	@cat $(TOP)/reports/eco.before_after.txt

final-top: $(TOP)/final/hxu_top.odb
	@cat $(TOP)/reports/final.summary.txt

gds-top: $(TOP)/final/hxu_top.gds $(TOP)/reports/layout.png

signoff-top: $(TOP)/final/hxu_top.gds
	$(SIGNOFF) run signoff/hxu_top.toml

synth-top: $(TOP)/synth/hxu_top.v
	@cat $(TOP)/reports/synth_cells.txt

floorplan-top: $(TOP)/floorplan.odb

place-top: $(TOP)/place.odb
	@cat $(TOP)/reports/place_wns.txt

check-top-floorplan: $(TOP)/place.odb
	$(TOP_ENV) DATABASE=$(TOP)/place.odb $(OPENROAD) -no_init -exit scripts/check_top_floorplan.tcl

early-top: $(TOP)/place.odb
	$(SIGNOFF) run signoff/hxu_top.toml --early $(TOP)/place.odb

# ----------------------------------------------------------------------
# top.mk    Cluster top flow, included by the Makefile
# ----------------------------------------------------------------------

.PHONY: synth-top floorplan-top place-top check-top-floorplan early-top

TOP       := build/hxu_top
TOP_SETUP := flow/hxu_top/setup.tcl
TOP_SDC   := constraints/hxu_top.func.sdc constraints/hxu_top.shift.sdc
TOP_ENV   := DESIGN=hxu_top BUILD_DIR=$(TOP)

# The partition is a black box here, read as its abstract. HALO_VIEWS can
# point at another set of views with the same file names.
TOP_RTL    := $(filter-out rtl/hxu_halo.sv,$(RTL_FILES))
HALO_VIEWS ?= $(HALO)/abstract
HALO_LEF   := $(HALO_VIEWS)/hxu_halo.lef
export HALO_VIEWS

TOP_SYNTH_IN     := $(TOP_RTL) flow/hxu_top/synth.tcl flow/lib/clock_gate_map.v $(FLOW_LIB) \
                    $(TOP_SETUP) $(HALO_VIEWS)/hxu_halo_slow.lib
TOP_FLOORPLAN_IN := flow/hxu_top/floorplan.tcl flow/hxu_top/regions.tcl flow/lib/scan.tcl $(FLOW_LIB) \
                    $(TOP_SETUP) $(TOP_SDC) $(HALO_VIEWS)/hxu_halo.lef
TOP_PLACE_IN     := flow/hxu_top/place.tcl flow/hxu_top/regions.tcl $(FLOW_LIB) $(TOP_SETUP) $(TOP_SDC) \
                    $(HALO_VIEWS)/hxu_halo_slow.lib $(HALO_VIEWS)/hxu_halo_fast.lib

$(TOP)/stamps/%: FORCE
	$(call stamp,$(TOP_$(shell echo $* | tr a-z A-Z)_IN))

$(TOP)/synth/hxu_top.v: $(HALO_LEF) $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(TOP)/logs/synth.log -c flow/hxu_top/synth.tcl > /dev/null

$(TOP)/floorplan.odb: $(TOP)/synth/hxu_top.v $(TOP)/stamps/floorplan
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/hxu_top/floorplan.tcl > $(TOP)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/logs/floorplan.log; exit 1; }

$(TOP)/place.odb: $(TOP)/floorplan.odb $(TOP)/stamps/place
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/hxu_top/place.tcl > $(TOP)/logs/place.log 2>&1 \
	  || { tail -20 $(TOP)/logs/place.log; exit 1; }

synth-top: $(TOP)/synth/hxu_top.v
	@cat $(TOP)/reports/synth_cells.txt

floorplan-top: $(TOP)/floorplan.odb

place-top: $(TOP)/place.odb
	@cat $(TOP)/reports/place_wns.txt

check-top-floorplan: $(TOP)/place.odb
	$(TOP_ENV) DATABASE=$(TOP)/place.odb $(OPENROAD) -no_init -exit scripts/check_top_floorplan.tcl

early-top: $(TOP)/place.odb
	$(SIGNOFF) run signoff/hxu_top.toml --early $(TOP)/place.odb
